#!/usr/bin/env python3

import argparse
import ast
import json
import operator
import tomllib

import results

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def evaluate(text, figures):
    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in figures:
                raise results.Unreadable(f"the bench printed no {node.id}")
            return figures[node.id]
        raise results.Unreadable(f"unreadable goal value: {text}")

    return value(ast.parse(text, mode="eval"))


def main():
    parser = argparse.ArgumentParser(description="Bench figures of a sign-off run against the level's goals")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of a run with the bench")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--record", help="results table")
    arguments = parser.parse_args()

    def body(check):
        with open(arguments.report) as file:
            report = json.load(file)
        with open(arguments.limits, "rb") as file:
            goals = tomllib.load(file).get("goal", [])

        # Figures count only from a workload run that passed.
        bench = report.get("checks", {}).get("bench")
        if bench is None:
            raise results.Unreadable(f"{arguments.report} has no bench check")
        workload = [item for item in bench["items"] if "workload" in item["name"]]
        if not workload:
            raise results.Unreadable("the bench has no workload run")
        for item in workload:
            if item["status"] != "pass":
                raise results.Unreadable(f"{item['name']} did not pass: {item['text'][:120]}")
        failed = [item["name"] for item in bench["items"] if item["status"] != "pass"]
        if failed:
            print(f"note: {len(failed)} of {len(bench['items'])} bench items failed ({' '.join(failed)}), "
                  "which the figures do not come from")
        figures = report.get("figures", {})

        judged = 0
        for goal in goals:
            text = goal.get("value", goal["figure"])
            if "bench_" not in text:
                continue
            value = evaluate(text, figures)
            good = ("max" not in goal or value <= goal["max"]) and ("min" not in goal or value >= goal["min"])
            bound = " and ".join(f"{key} {goal[key]}" for key in ("min", "max") if key in goal)
            check.judge(goal["figure"], f"{value:g}", bound, good, f"{text} = {value:g}, {bound}")
            judged += 1
        if not judged:
            raise results.Unreadable(f"{arguments.limits} has no goal on a bench figure")

    results.run(f"bench-{arguments.level}", arguments.record, body)


if __name__ == "__main__":
    main()
